#!/usr/bin/env python3
"""DEF work for the metal-only ECO route: hold, splice and check."""

import argparse
import re
import sys
from collections import Counter


class DefError(Exception):
    pass


# LEF

def read_lef(paths):
    """Layer widths, via shapes and macro pin shapes, in DEF units (1000 a micron)."""
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as file:
            lines = file.read().splitlines()
        block = []
        index = 0
        while index < len(lines):
            words = lines[index].replace(';', ' ; ').split()
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword in ('PROPERTYDEFINITIONS', 'UNITS') and not block:
                block = [keyword, keyword]
            elif keyword == 'SITE' and not block and len(words) == 2:
                block = ['SITE', words[1]]
            elif keyword == 'LAYER' and not block and len(words) >= 2:
                block = ['LAYER', words[1]]
            elif keyword == 'VIA' and not block and len(words) >= 2:
                block = ['VIA', words[1]]
                vias[words[1]] = []
                via_layer = None
            elif keyword == 'VIARULE' and not block:
                block = ['VIARULE', words[1]]
            elif keyword == 'MACRO' and not block:
                block = ['MACRO', words[1]]
                macros[words[1]] = {'size': None, 'pins': {}}
                pin = None
            elif keyword == 'END' and block and len(words) >= 2 and words[1] == block[1]:
                block = []
            elif block and block[0] == 'LAYER' and keyword == 'WIDTH' and len(words) == 3:
                widths[block[1]] = round(float(words[1]) * 1000)
            elif block and block[0] == 'VIA':
                if keyword == 'LAYER':
                    via_layer = words[1]
                elif keyword == 'RECT':
                    vias[block[1]].append((via_layer, scaled_rect(words[1:5])))
            elif block and block[0] == 'MACRO':
                macro = macros[block[1]]
                if keyword == 'SIZE':
                    macro['size'] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif keyword == 'PIN':
                    pin = words[1]
                    macro['pins'].setdefault(pin, [])
                    port_layer = None
                elif keyword == 'END' and pin is not None and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif keyword == 'LAYER' and pin is not None:
                    port_layer = words[1]
                elif keyword == 'RECT' and pin is not None:
                    if words[1].upper() == 'MASK':
                        words = words[2:]
                    macro['pins'][pin].append((port_layer, scaled_rect(words[1:5])))
                elif keyword == 'POLYGON' and pin is not None:
                    raise DefError(f'{path}: polygon pin {block[1]}/{pin} is not read')
    return widths, vias, macros


def scaled_rect(words):
    x1, y1, x2, y2 = (round(float(word) * 1000) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF sections and entries

def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {'text': text, 'sections': {}}
    for name in ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS'):
        match = re.search(r'^%s \d+ ;\n(.*?)^END %s\n' % (name, name), text, re.S | re.M)
        if not match:
            if name in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
                raise DefError(f'{path}: no {name} section')
            continue
        design['sections'][name] = (match.start(), match.end(), entries(match.group(1), path, name))
    return design


def entries(body, path, section):
    """Entries of a section by name, as their token lists."""
    found = {}
    order = []
    tokens = body.split()
    index = 0
    while index < len(tokens):
        if tokens[index] != '-':
            raise DefError(f'{path}: {section} entry does not start with "-" near {" ".join(tokens[index:index + 6])}')
        end = index + 1
        while end < len(tokens) and tokens[end] != ';':
            end += 1
        if end == len(tokens):
            raise DefError(f'{path}: {section} entry {tokens[index + 1]} has no ";"')
        name = str(len(order)) if section == 'BLOCKAGES' else tokens[index + 1]
        if name in found:
            raise DefError(f'{path}: {section} entry {name} appears twice')
        found[name] = tokens[index + 1:end]
        order.append(name)
        index = end + 1
    return {'entries': found, 'order': order}


def split_net(tokens):
    """Name, connections and the net's properties, with its wiring by status."""
    name = tokens[0]
    index = 1
    connections = []
    while index < len(tokens) and tokens[index] == '(':
        close = tokens.index(')', index)
        connections.append(tuple(tokens[index + 1:close]))
        index = close + 1
    properties = []
    wiring = []
    while index < len(tokens):
        if tokens[index] != '+':
            raise DefError(f'net {name}: unread token {tokens[index]}')
        end = index + 1
        while end < len(tokens) and tokens[end] != '+':
            end += 1
        words = tokens[index + 1:end]
        if words and words[0] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            wiring.append(words)
        else:
            properties.append(tuple(words))
        index = end
    return name, connections, properties, wiring


def elements(words):
    """The NEW-separated statements of one wiring block, with '*' resolved."""
    status = words[0]
    found = []
    current = []
    for word in words[1:]:
        if word == 'NEW':
            found.append(current)
            current = []
        else:
            current.append(word)
    found.append(current)
    resolved = []
    for element in found:
        last = None
        out = []
        index = 0
        while index < len(element):
            word = element[index]
            if word == '(' and element[index - 1] != 'RECT':
                close = element.index(')', index)
                values = element[index + 1:close]
                if len(values) < 2 or len(values) > 3:
                    raise DefError(f'unread point {" ".join(values)}')
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                last = (x, y)
                out.append(('point', x, y, int(values[2]) if len(values) == 3 else None))
                index = close + 1
            elif word == 'RECT':
                values = element[index + 2:index + 6]
                if element[index + 1] != '(' or element[index + 6] != ')':
                    raise DefError(f'unread RECT in {" ".join(element)}')
                out.append(('rect',) + tuple(int(value) for value in values))
                index += 7
            elif word in ('TAPER', 'VIRTUAL'):
                out.append((word.lower(),))
                index += 1
            elif word in ('MASK', 'TAPERRULE', 'STYLE'):
                raise DefError(f'unread {word} in {" ".join(element)}')
            elif index == 0:
                out.append(('layer', word))
                index += 1
            else:
                out.append(('via', word))
                index += 1
        resolved.append((status, tuple(out)))
    return resolved


# Geometry of regular wiring

def wire_shapes(net_tokens, widths, vias, rules, via_layers):
    """Rectangles (layer, box, ruled) and vias (name, x, y, layer, ruled) of a net's regular wiring.

    A shape is ruled where the net's non-default rule applies, which is
    everywhere but its tapered pieces at the pins."""
    name, _, properties, wiring = split_net(net_tokens)
    rule = None
    for words in properties:
        if words[0] == 'NONDEFAULTRULE':
            rule = rules[words[1]]
    rects = []
    placed_vias = []
    for words in wiring:
        for status, element in elements(words):
            layer = None
            taper = False
            previous = None
            for item in element:
                kind = item[0]
                if kind == 'layer':
                    layer = item[1]
                elif kind == 'taper':
                    taper = True
                elif kind == 'virtual':
                    previous = None
                elif kind == 'point':
                    point = item[1:]
                    if previous is not None:
                        width = widths[layer]
                        if rule and not taper and layer in rule:
                            width = rule[layer]
                        rects.append((layer, segment(previous, point, width, name), bool(rule) and not taper))
                    previous = point
                elif kind == 'via':
                    if previous is None:
                        raise DefError(f'net {name}: via {item[1]} without a point')
                    placed_vias.append((item[1], previous[0], previous[1], layer, bool(rule) and not taper))
                    lower, upper = via_layers[item[1]]
                    layer = upper if layer == lower else lower
                elif kind == 'rect':
                    x, y = previous[0], previous[1]
                    rects.append((layer, (x + item[1], y + item[2], x + item[3], y + item[4]), bool(rule) and not taper))
    return rects, placed_vias


def segment(start, end, width, name):
    x1, y1, ext1 = start
    x2, y2, ext2 = end
    half = width // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            x1, x2, ext1, ext2 = x2, x1, ext2, ext1
        return (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            y1, y2, ext1, ext2 = y2, y1, ext2, ext1
        return (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    if x1 == x2 and y1 == y2:
        reach = max(half, ext1, ext2)
        return (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    raise DefError(f'net {name}: diagonal segment {start} {end}')


def nondefault_rules(design):
    rules = {}
    section = design['sections'].get('NONDEFAULTRULES')
    if not section:
        return rules
    for name, tokens in section[2]['entries'].items():
        rule = {}
        for index, token in enumerate(tokens):
            if token == 'LAYER' and tokens[index + 2] == 'WIDTH':
                rule[tokens[index + 1]] = int(tokens[index + 3])
        rules[name] = rule
    return rules


def rule_name(properties):
    return next((words[1] for words in properties if words[0] == 'NONDEFAULTRULE'), None)


def lef_spacings(tech_lef):
    """Each routing layer's least spacing, from its SPACING or the first row of its table."""
    spacings = {}
    layer = None
    with open(tech_lef) as file:
        for line in file:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == 'LAYER' and len(words) == 2:
                layer = words[1]
            elif keyword == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and keyword == 'SPACING' and len(words) == 2:
                spacings.setdefault(layer, round(float(words[1]) * 1000))
            elif layer and keyword == 'WIDTH' and len(words) >= 3 and float(words[1]) == 0:
                spacings[layer] = round(float(words[2]) * 1000)
    return spacings


def rule_keepouts(rects, placed_vias, vias, rule_spacing, layer_spacings):
    """Metal around a held net's ruled shapes that keeps new wires at the rule's spacing.

    Each ruled box grows by the rule's spacing less the layer's own, which
    the router keeps anyway."""
    boxes = []
    ruled = [(layer, box) for layer, box, flag in rects if flag]
    for via, x, y, _, flag in placed_vias:
        if flag:
            ruled += [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                      for layer, box in vias[via] if layer in rule_spacing]
    for layer, (x1, y1, x2, y2) in ruled:
        grow = rule_spacing.get(layer, 0) - layer_spacings.get(layer, 0)
        if grow > 0:
            boxes.append((layer, (x1 - grow, y1 - grow, x2 + grow, y2 + grow)))
    return boxes


def rule_spacings(design):
    """Spacing of each non-default rule by layer."""
    spacings = {}
    section = design['sections'].get('NONDEFAULTRULES')
    if not section:
        return spacings
    for name, tokens in section[2]['entries'].items():
        spacings[name] = {tokens[index + 1]: int(tokens[tokens.index('SPACING', index) + 1])
                          for index, token in enumerate(tokens) if token == 'LAYER'}
    return spacings


def metal(tokens, widths, vias, rules, via_layers):
    """Every metal box (layer, box, ruled) of a net's wiring, vias included."""
    rects, placed_vias = wire_shapes(tokens, widths, vias, rules, via_layers)
    boxes = list(rects)
    for via, x, y, _, ruled in placed_vias:
        if via not in vias:
            raise DefError(f'net {tokens[0]}: via {via} has no LEF shapes')
        boxes += [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), ruled)
                  for layer, box in vias[via] if layer in widths]
    return boxes


def rule_spacing_misses(nets, touched, widths, vias, rules, via_layers, spacings):
    """Touched nets' metal closer to a net with a non-default rule than that rule's spacing.

    The held route sees the clock nets as special wiring, which has no rule
    of its own, so the router keeps only the layer's own spacing to them."""
    step = 5000
    grid = {}
    for name, tokens in nets.items():
        rule = rule_name(split_net(tokens)[2])
        if rule is None or name in touched:
            continue
        for layer, box, ruled in metal(tokens, widths, vias, rules, via_layers):
            spacing = spacings[rule].get(layer)
            if spacing is None or not ruled:
                continue
            for i in range((box[0] - spacing) // step, (box[2] + spacing) // step + 1):
                for j in range((box[1] - spacing) // step, (box[3] + spacing) // step + 1):
                    grid.setdefault((layer, i, j), []).append((box, spacing, name))
    misses = []
    for name in sorted(touched):
        if name not in nets:
            continue
        for layer, box, _ in metal(nets[name], widths, vias, rules, via_layers):
            seen = set()
            for i in range(box[0] // step, box[2] // step + 1):
                for j in range(box[1] // step, box[3] // step + 1):
                    for other, spacing, other_name in grid.get((layer, i, j), []):
                        gap_x = max(other[0] - box[2], box[0] - other[2], 0)
                        gap_y = max(other[1] - box[3], box[1] - other[3], 0)
                        if (gap_x * gap_x + gap_y * gap_y) < spacing * spacing and (other_name, other) not in seen:
                            seen.add((other_name, other))
                            misses.append((name, other_name, layer, box, (gap_x * gap_x + gap_y * gap_y) ** 0.5))
    return misses


def layers_of_vias(design, vias, routing_layers):
    """The two routing layers of each via, from the LEF and the DEF's own VIAS."""
    found = {}
    for name, shapes in vias.items():
        layers = [layer for layer, _ in shapes if layer in routing_layers]
        ordered = [layer for layer in routing_layers if layer in layers]
        if len(ordered) == 2:
            found[name] = tuple(ordered)
    section = design['sections'].get('VIAS')
    if section:
        for name, tokens in section[2]['entries'].items():
            index = tokens.index('LAYERS')
            found[name] = (tokens[index + 1], tokens[index + 3])
    return found


def routing_layer_order(tech_lef):
    order = []
    with open(tech_lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == 'TYPE' and words[1].upper().startswith('ROUTING'):
                order.append(current)
            elif len(words) >= 2 and words[0].upper() == 'LAYER':
                current = words[1]
    return order


# Hold: every other net becomes a special net with its shapes as special wires

def hold(args):
    widths, vias, _ = read_lef([args.tech_lef])
    design = read_def(args.input)
    touched = read_names(args.touched)
    rules = nondefault_rules(design)
    spacings = rule_spacings(design)
    layer_spacings = lef_spacings(args.tech_lef)
    via_layers = layers_of_vias(design, vias, routing_layer_order(args.tech_lef))
    nets = design['sections']['NETS'][2]
    missing = touched - set(nets['entries'])
    if missing:
        raise DefError(f'touched nets not in {args.input}: {" ".join(sorted(missing))}')

    kept = []
    held = []
    for name in nets['order']:
        tokens = nets['entries'][name]
        _, connections, properties, _ = split_net(tokens)
        if name in touched:
            # The touched nets lose their old wiring here.
            kept.append('    - ' + name + ''.join(f' ( {" ".join(pin)} )' for pin in connections)
                        + ''.join(' + ' + ' '.join(words) for words in properties) + ' ;')
            continue
        rects, placed_vias = wire_shapes(tokens, widths, vias, rules, via_layers)
        boxes = [(layer, box) for layer, box, _ in rects]
        if rule_name(properties):
            boxes += rule_keepouts(rects, placed_vias, vias, spacings[rule_name(properties)], layer_spacings)
        lines = ['    - ' + name + ''.join(f' ( {" ".join(pin)} )' for pin in connections)]
        use = [words for words in properties if words[0] == 'USE']
        if use:
            lines[0] += ' + USE ' + use[0][1]
        wiring = [f'{layer} 0 ( {x} {y} ) {via}' for via, x, y, layer, _ in placed_vias]
        wiring += [held_path(layer, box) for layer, box in boxes]
        for index, statement in enumerate(wiring):
            lines.append(f'      {"+ ROUTED" if index == 0 else "NEW"} {statement}')
        lines.append('    ;')
        held.append('\n'.join(lines))

    text = design['text']
    special_start, special_end, special = design['sections']['SPECIALNETS']
    nets_start, nets_end, _ = design['sections']['NETS']
    special_body = text[special_start:special_end]
    special_body = re.sub(r'^SPECIALNETS \d+ ;', f'SPECIALNETS {len(special["order"]) + len(held)} ;',
                          special_body, flags=re.M)
    special_body = special_body.replace('END SPECIALNETS\n', '\n'.join(held) + '\nEND SPECIALNETS\n')
    nets_body = f'NETS {len(kept)} ;\n' + '\n'.join(kept) + '\nEND NETS\n'
    if special_end > nets_start:
        raise DefError('NETS comes before SPECIALNETS')
    out = text[:special_start] + special_body + text[special_end:nets_start] + nets_body + text[nets_end:]
    with open(args.output, 'w') as file:
        file.write(out)
    print(f'eco_def: {len(held)} nets held as special wiring, {len(kept)} left to route')


def held_path(layer, box):
    """A special path that the detailed router reads back as this box.

    The router takes a special wire as a centre line with half its width
    added at both ends, so the path given here is that much shorter. An odd
    width is rounded up, so the router sees at most 1 nm more metal."""
    x1, y1, x2, y2 = box
    horizontal = x2 - x1 >= y2 - y1
    if not horizontal:
        x1, y1, x2, y2 = y1, x1, y2, x2
    width = (y2 - y1) + (y2 - y1) % 2
    centre = (y1 + y2 + 1) // 2
    start, end = x1 + width // 2, x2 - width // 2
    if end < start:
        start = end = (x1 + x2 + 1) // 2
    if horizontal:
        return f'{layer} {width} ( {start} {centre} ) ( {end} {centre} )'
    return f'{layer} {width} ( {centre} {start} ) ( {centre} {end} )'


# Splice: the touched nets' wiring from the routed scratch DEF into the real DEF

def splice(args):
    design = read_def(args.input)
    routed = read_def(args.routed)
    touched = read_names(args.touched)
    nets_start, nets_end, nets = design['sections']['NETS']
    routed_nets = routed['sections']['NETS'][2]['entries']
    lines = [f'NETS {len(nets["order"])} ;']
    for name in nets['order']:
        tokens = nets['entries'][name]
        if name in touched:
            if name not in routed_nets:
                raise DefError(f'{args.routed} has no net {name}')
            tokens = routed_nets[name]
            if split_net(tokens)[1] != split_net(nets['entries'][name])[1]:
                raise DefError(f'net {name}: connections differ between {args.input} and {args.routed}')
        lines.append('    - ' + ' '.join(tokens) + ' ;')
    text = design['text']
    out = text[:nets_start] + '\n'.join(lines) + '\nEND NETS\n' + text[nets_end:]
    with open(args.output, 'w') as file:
        file.write(out)
    print(f'eco_def: wiring of {len(touched)} nets spliced into {args.output}')


# Check

def canonical_net(tokens):
    name, connections, properties, wiring = split_net(tokens)
    statements = Counter()
    for words in wiring:
        statements.update(elements(words))
    return (Counter(connections), sorted(properties), statements)


def connected(tokens, design, widths, vias, macros, rules, via_layers, top_pins):
    """Pins of the net that its wiring does not join to the first pin, and loose pieces."""
    name, connections, _, _ = split_net(tokens)
    rects, placed_vias = wire_shapes(tokens, widths, vias, rules, via_layers)
    shapes = []
    owners = []
    for layer, box, _ in rects:
        shapes.append([(layer, box)])
        owners.append(None)
    for via, x, y, _, _ in placed_vias:
        if via not in vias:
            raise DefError(f'net {name}: via {via} has no LEF shapes')
        shapes.append([(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in vias[via]])
        owners.append(None)
    components = design['sections']['COMPONENTS'][2]['entries']
    for pin in connections:
        if pin[0] == 'PIN':
            shapes.append(top_pins[pin[1]])
        else:
            shapes.append(pin_shapes(components[pin[0]], pin[1], macros))
        owners.append(pin)
    parent = list(range(len(shapes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, group in enumerate(shapes):
        for layer, box in group:
            by_layer.setdefault(layer, []).append((box, index))
    for items in by_layer.values():
        items.sort()
        for position, (box, index) in enumerate(items):
            for other, other_index in items[position + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and box[1] <= other[3]:
                    parent[find(index)] = find(other_index)
    roots = {find(index) for index in range(len(shapes))}
    first = find(len(rects) + len(placed_vias)) if connections else None
    open_pins = [owner for index, owner in enumerate(owners) if owner and find(index) != first]
    return open_pins, len(roots)


def pin_shapes(component, pin, macros):
    master = macros.get(component[1])
    if master is None:
        raise DefError(f'no LEF macro {component[1]}')
    index = next(i for i, token in enumerate(component) if token in ('PLACED', 'FIXED'))
    x, y = int(component[index + 2]), int(component[index + 3])
    orient = component[index + 5]
    width, height = master['size']
    if pin not in master['pins'] or not master['pins'][pin]:
        raise DefError(f'no shapes for pin {component[1]}/{pin}')
    found = []
    for layer, (x1, y1, x2, y2) in master['pins'][pin]:
        if orient == 'N':
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == 'FS':
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == 'S':
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == 'FN':
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            raise DefError(f'orientation {orient} of {component[0]} is not read')
        found.append((layer, box))
    return found


def top_pin_shapes(design):
    """Shapes of the top's pins by net, each port's shapes moved to its own place."""
    found = {}
    section = design['sections'].get('PINS')
    if not section:
        return found
    for tokens in section[2]['entries'].values():
        net = tokens[tokens.index('NET') + 1]
        pending = []
        for index, token in enumerate(tokens):
            if token == 'LAYER':
                x1, y1, x2, y2 = (int(tokens[index + k]) for k in (3, 4, 7, 8))
                pending.append((tokens[index + 1], (x1, y1, x2, y2)))
            elif token in ('PLACED', 'FIXED', 'COVER') and tokens[index - 1] == '+':
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orient != 'N':
                    raise DefError(f'top pin {tokens[0]}: orientation {orient} is not read')
                found.setdefault(net, []).extend(
                    (layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in pending)
                pending = []
    return found


def check(args):
    before = read_def(args.before)
    after = read_def(args.after)
    touched = read_names(args.touched)
    failures = []

    # Cells and places, top pins, power
    for section in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'BLOCKAGES'):
        old = before['sections'].get(section)
        new = after['sections'].get(section)
        if (old is None) != (new is None):
            failures.append(f'{section}: section present in only one DEF')
            continue
        if old is None:
            continue
        old_entries, new_entries = old[2]['entries'], new[2]['entries']
        for name in sorted(set(old_entries) | set(new_entries)):
            if old_entries.get(name) != new_entries.get(name):
                failures.append(f'{section} {name}: changed')
        print(f'eco_def: {section}, {len(old_entries)} entries compared')

    # Untouched nets, shape by shape and via by via
    old_nets = before['sections']['NETS'][2]['entries']
    new_nets = after['sections']['NETS'][2]['entries']
    if set(old_nets) != set(new_nets):
        for name in sorted(set(old_nets) ^ set(new_nets)):
            failures.append(f'net {name}: in only one DEF')
    moved = 0
    for name in sorted(set(old_nets) & set(new_nets)):
        if name in touched:
            continue
        if canonical_net(old_nets[name]) != canonical_net(new_nets[name]):
            moved += 1
            failures.append(f'net {name}: wiring changed')
    print(f'eco_def: {len(old_nets) - len(touched)} untouched nets compared, {moved} changed')

    # Touched nets: same connections, wiring as routed, and joined
    routed = read_def(args.routed)['sections']['NETS'][2]['entries'] if args.routed else {}
    widths, vias, macros = read_lef(args.lef)
    rules = nondefault_rules(after)
    via_layers = layers_of_vias(after, vias, routing_layer_order(args.lef[0]))
    top_pins = top_pin_shapes(after)
    opens = 0
    for name in sorted(touched):
        if name not in new_nets:
            failures.append(f'net {name}: touched net missing')
            continue
        old = canonical_net(old_nets[name])
        new = canonical_net(new_nets[name])
        if old[0] != new[0]:
            failures.append(f'net {name}: connections changed by the route')
        if args.routed and new != canonical_net(routed[name]):
            failures.append(f'net {name}: wiring differs from the routed scratch DEF')
        if len(new[0]) < 2:
            continue
        open_pins, pieces = connected(new_nets[name], after, widths, vias, macros, rules, via_layers, top_pins)
        if open_pins or pieces != 1:
            opens += 1
            failures.append(f'net {name}: {len(open_pins)} pins not joined, {pieces} pieces'
                            + ''.join(f' ({" ".join(pin)})' for pin in open_pins[:4]))
    print(f'eco_def: {len(touched)} touched nets checked, {opens} not fully joined')

    # Non-default rule spacing to the clock nets
    misses = rule_spacing_misses(new_nets, touched, widths, vias, rules, via_layers, rule_spacings(after))
    for name, other, layer, box, gap in misses:
        failures.append(f'net {name}: {layer} at {box} is {gap / 1000:.3f} um from {other}, under its rule spacing')
    print(f'eco_def: {len(misses)} touched shapes closer to a net with a non-default rule than its spacing')

    for failure in failures[:50]:
        print(f'eco_def: {failure}')
    if failures:
        print(f'eco_def: FAIL, {len(failures)} differences')
        return 1
    print('eco_def: pass')
    return 0


def read_names(path):
    with open(path) as file:
        names = {line.strip() for line in file if line.strip()}
    if not names:
        raise DefError(f'{path} names no net')
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('hold')
    command.add_argument('--tech-lef', required=True)
    command.add_argument('--touched', required=True)
    command.add_argument('input')
    command.add_argument('output')
    command = commands.add_parser('splice')
    command.add_argument('--touched', required=True)
    command.add_argument('input')
    command.add_argument('routed')
    command.add_argument('output')
    command = commands.add_parser('check')
    command.add_argument('--touched', required=True)
    command.add_argument('--lef', action='append', required=True, help='technology LEF first')
    command.add_argument('--routed')
    command.add_argument('before')
    command.add_argument('after')
    args = parser.parse_args()
    try:
        if args.command == 'hold':
            hold(args)
        elif args.command == 'splice':
            splice(args)
        else:
            return check(args)
    except (DefError, OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f'eco_def: FAIL, {type(error).__name__}: {error}')
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
