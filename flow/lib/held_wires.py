#!/usr/bin/env python3
# Held wires of a metal-only ECO

import argparse
import re
import sys

LOW_METALS = ('Metal1', 'Metal2', 'Metal3')
LOW_CUTS = ('Via1', 'Via2')
TAP_LENGTH = 480
TAP_GAP = 300
WINDOW_MARGIN = 60000
# Halos of blockage round the held wires that the new wires keep away from:
# 600 nm round a near-critical net leaves the two tracks beside it free of
# new wires on Metal2 and Metal3, and 250 nm round a clock net the one track
# beside it. The pins and taps of the new wiring are kept clear of halos by
# 1200 nm, so that each keeps its access.
PROTECT_HALO = 600
CLOCK_HALO = 250
HALO_CLEAR = 1200
HALO_LAYERS = ('Metal2', 'Metal3')
BUCKET = 20000


def fail(text):
    print(f'HELD WIRES FAIL: {text}')
    sys.exit(1)


# LEF: routing layer widths, via shapes and the pins of each cell
def parse_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        lines = open(path).read().split('\n')
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == 'LAYER' and len(words) == 2:
                name = words[1]
                layer = {'width': None, 'type': None}
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                    inner = lines[index].split()
                    if inner[:1] == ['TYPE']:
                        layer['type'] = inner[1]
                    if inner[:1] == ['WIDTH'] and len(inner) == 3:
                        layer['width'] = round(float(inner[1]) * 1000)
                    index += 1
                layers[name] = layer
            elif len(words) >= 2 and words[0] in ('VIA', 'Via') and not lines[index].startswith(' '):
                name = words[1]
                shapes = []
                current = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                    inner = lines[index].replace(';', ' ').split()
                    if inner[:1] == ['LAYER']:
                        current = inner[1]
                    if inner[:1] == ['RECT']:
                        x0, y0, x1, y1 = (round(float(value) * 1000) for value in inner[1:5])
                        shapes.append((current, (x0, y0, x1, y1)))
                    index += 1
                vias[name] = shapes
            elif len(words) == 2 and words[0] == 'MACRO':
                name = words[1]
                macro = {'size': None, 'pins': {}}
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                    inner = lines[index].replace(';', ' ').split()
                    if inner[:1] == ['SIZE']:
                        macro['size'] = (round(float(inner[1]) * 1000), round(float(inner[3]) * 1000))
                    if inner[:1] == ['PIN']:
                        pin = inner[1]
                        shapes = []
                        current = None
                        index += 1
                        while index < len(lines) and lines[index].split()[:2] != ['END', pin]:
                            pin_words = lines[index].replace(';', ' ').split()
                            if pin_words[:1] == ['LAYER']:
                                current = pin_words[1]
                            if pin_words[:1] == ['RECT']:
                                x0, y0, x1, y1 = (round(float(value) * 1000) for value in pin_words[1:5])
                                shapes.append((current, (x0, y0, x1, y1)))
                            index += 1
                        macro['pins'][pin] = shapes
                    index += 1
                macros[name] = macro
            index += 1
    return layers, vias, macros


# DEF: the text around the nets, the components, and each net's statement
def parse_def(path):
    text = open(path).read()
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    head = text[:start + 1]
    tail = text[end + 1:]
    body = text[text.index('\n', start + 1) + 1:end + 1]
    statements = re.split(r'(?m)^(?=\s*- )', body)
    nets = []
    for statement in statements:
        if statement.strip():
            nets.append(parse_net(statement))
    components = {}
    section = head[head.index('\nCOMPONENTS '):head.index('\nEND COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    return head, nets, tail, components


def parse_net(statement):
    name = statement.split()[1]
    routed = statement.find('+ ROUTED')
    if routed < 0:
        header = statement.rstrip().rstrip(';').rstrip()
        elements = []
    else:
        header = statement[:routed].rstrip()
        wiring = statement[routed + len('+ ROUTED'):].rstrip().rstrip(';')
        elements = [part.strip() for part in re.split(r'\bNEW\b', wiring) if part.strip()]
    connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header)
    ndr = re.search(r'\+\s*NONDEFAULTRULE\s+(\S+)', header)
    return {'name': name, 'header': header, 'elements': elements, 'connections': connections,
            'ndr': ndr.group(1) if ndr else None}


def write_net(net, out):
    out.write(net['header'])
    if net['elements']:
        out.write('\n      + ROUTED ' + '\n      NEW '.join(net['elements']))
    out.write(' ;\n')


def ndr_widths(head):
    widths = {}
    section = re.search(r'\nNONDEFAULTRULES.*?\nEND NONDEFAULTRULES', head, re.S)
    if section:
        for rule in re.finditer(r'-\s+(\S+)(.*?);', section.group(0), re.S):
            for layer, width in re.findall(r'LAYER\s+(\S+)\s+WIDTH\s+(\d+)', rule.group(2)):
                widths[(rule.group(1), layer)] = int(width)
    return widths


# Shapes of one routing element, as (layer, box) pairs
def element_shapes(element, net, geometry):
    layers, vias, widths = geometry
    tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    width = widths.get((net['ndr'], layer)) or layers[layer]['width']
    points = []
    shapes = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == '*' else int(values[0])
            y = points[-1][1] if values[1] == '*' else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
            index = close + 1
        elif token == 'RECT':
            close = tokens.index(')', index)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
            x, y = points[-1][:2]
            shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
            index = close + 1
        elif token in ('MASK', 'VIRTUAL', 'TAPER', 'STYLE'):
            index += 2 if token in ('MASK', 'STYLE') else 1
        else:
            if token not in vias:
                fail(f'unknown via {token} on net {net["name"]}')
            x, y = points[-1][:2]
            for via_layer, (x0, y0, x1, y1) in vias[token]:
                shapes.append((via_layer, (x + x0, y + y0, x + x1, y + y1)))
            index += 1
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        half = width // 2
        begin = half if e0 is None else e0
        finish = half if e1 is None else e1
        if y0 == y1:
            left, right = (x0, x1) if x0 <= x1 else (x1, x0)
            ext_left, ext_right = (begin, finish) if x0 <= x1 else (finish, begin)
            shapes.append((layer, (left - ext_left, y0 - half, right + ext_right, y0 + half)))
        else:
            low, high = (y0, y1) if y0 <= y1 else (y1, y0)
            ext_low, ext_high = (begin, finish) if y0 <= y1 else (finish, begin)
            shapes.append((layer, (x0 - half, low - ext_low, x0 + half, high + ext_high)))
    return shapes


def segment_of(element, net, geometry):
    tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
    if 'RECT' in tokens or tokens[0] not in ('Metal2', 'Metal3'):
        return None
    points = []
    index = 1
    while index < len(tokens) and tokens[index] == '(':
        close = tokens.index(')', index)
        values = tokens[index + 1:close]
        x = points[-1][0] if values[0] == '*' else int(values[0])
        y = points[-1][1] if values[1] == '*' else int(values[1])
        points.append((x, y))
        index = close + 1
    if len(points) != 2 or index != len(tokens):
        return None
    return tokens[0], points[0], points[1]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(shapes_a, shapes_b):
    return any(layer_a == layer_b and touches(box_a, box_b)
               for layer_a, box_a in shapes_a for layer_b, box_b in shapes_b)


def pin_shapes(instance, pin, components, macros):
    if instance == 'PIN':
        return []
    master, x, y, orient = components[instance]
    macro = macros.get(master)
    if macro is None or pin not in macro['pins']:
        fail(f'no pin shape for {instance}/{pin} ({master})')
    width, height = macro['size']
    shapes = []
    for layer, (x0, y0, x1, y1) in macro['pins'][pin]:
        if orient == 'N':
            box = (x + x0, y + y0, x + x1, y + y1)
        elif orient == 'S':
            box = (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
        elif orient == 'FN':
            box = (x + width - x1, y + y0, x + width - x0, y + y1)
        elif orient == 'FS':
            box = (x + x0, y + height - y1, x + x1, y + height - y0)
        else:
            fail(f'orientation {orient} of {instance}')
        shapes.append((layer, box))
    return shapes


def protected(shapes):
    return any(layer not in LOW_METALS + LOW_CUTS for layer, box in shapes)


# Remove the leaves of a net's wiring that no longer reach a pin or a tap.
# Elements above Metal3 are never removed unless told.
def element_nodes(element, vias_layers):
    """Return the element's joints as (layer, x, y), its segment if any, and whether it is a patch."""
    tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    points = []
    nodes = []
    patch = False
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == '*' else int(values[0])
            y = points[-1][1] if values[1] == '*' else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == 'RECT':
            patch = True
            index = tokens.index(')', index) + 1
        elif token in ('MASK', 'STYLE'):
            index += 2
        elif token in ('VIRTUAL', 'TAPER'):
            index += 1
        else:
            bottom, top = vias_layers[token]
            x, y = points[-1]
            nodes.extend([(bottom, x, y), (top, x, y)])
            index += 1
    nodes.extend((layer, x, y) for x, y in points)
    segment = (layer, points[0], points[1]) if len(points) == 2 else None
    return nodes, segment, patch and len(points) == 1


def via_layers(vias, layers):
    result = {}
    for name, shapes in vias.items():
        metals = [layer for layer, box in shapes if layers.get(layer, {}).get('type') == 'ROUTING']
        if len(metals) >= 2:
            result[name] = (metals[0], metals[-1])
    return result


# List the joints of living elements that meet nothing: (node, element)
def open_ends(nodes_list, alive, pins):
    owners = {}
    for index in alive:
        nodes, segment, patch = nodes_list[index]
        if patch:
            continue
        for node in nodes:
            owners.setdefault(node, set()).add(index)
    ends = []
    for index in alive:
        nodes, segment, patch = nodes_list[index]
        if patch:
            continue
        for node in set(nodes):
            if len(owners[node]) > 1 or any(on_segment(node, nodes_list[other][1]) for other in alive
                                             if other != index and nodes_list[other][1] is not None):
                continue
            layer, x, y = node
            if any(pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for shapes in pins for pin_layer, box in shapes):
                continue
            ends.append((node, index))
    return ends


def on_segment(node, segment):
    layer, (x0, y0), (x1, y1) = segment
    return (node[0] == layer and min(x0, x1) <= node[1] <= max(x0, x1)
            and min(y0, y1) <= node[2] <= max(y0, y1) and (x0 == x1 or y0 == y1))


# Remove the stubs that led to pins which left the net: walk back from those
# pins through joints, dropping each element whose other joints lead nowhere.
# Elements above Metal3 are never removed unless told.
def prune(elements, element_shapes_list, nodes_list, pins, anchors, removed_pins, keep_high=True):
    count = len(elements)
    joints = {}
    for index, (nodes, segment, patch) in enumerate(nodes_list):
        for node in nodes:
            joints.setdefault(node, set()).add(index)
    # T-junctions: a joint inside another element's segment
    for index, (nodes, segment, patch) in enumerate(nodes_list):
        if segment is None:
            continue
        for node, owners in joints.items():
            if index not in owners and on_segment(node, segment):
                owners.add(index)

    def node_in_pin(node, pin_list):
        layer, x, y = node
        return any(pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for shapes in pin_list for pin_layer, box in shapes)

    kept_pin_nodes = {node for node in joints if node_in_pin(node, pins)}
    removed_pin_nodes = {node for node in joints if node_in_pin(node, removed_pins)}
    alive = set(range(count))

    def dead_end(index):
        nodes, segment, patch = nodes_list[index]
        if patch:
            node = nodes[0]
            return not any(other in alive and not nodes_list[other][2] for other in joints[node] - {index})
        live = 0
        for node in set(nodes) | {n for n, owners in joints.items() if index in owners}:
            if node in kept_pin_nodes or any(other in alive and not nodes_list[other][2] for other in joints[node] - {index}):
                live += 1
        return live <= 1

    waiting = sorted({index for node in removed_pin_nodes for index in joints[node]})
    while waiting:
        index = waiting.pop()
        if index not in alive or index in anchors:
            continue
        if keep_high and protected(element_shapes_list[index]):
            continue
        if dead_end(index):
            alive.discard(index)
            nodes = set(nodes_list[index][0]) | {n for n, owners in joints.items() if index in owners}
            for node in nodes:
                waiting.extend(other for other in joints[node] if other in alive)
    return alive


def intersection(box, hole):
    part = (max(box[0], hole[0]), max(box[1], hole[1]), min(box[2], hole[2]), min(box[3], hole[3]))
    return part if part[2] > part[0] and part[3] > part[1] else None


def subtract(box, hole):
    if not touches(box, hole) or box[2] <= hole[0] or hole[2] <= box[0] or box[3] <= hole[1] or hole[3] <= box[1]:
        return [box]
    parts = [(box[0], box[1], hole[0], box[3]), (hole[2], box[1], box[2], box[3]),
             (max(box[0], hole[0]), box[1], min(box[2], hole[2]), hole[1]),
             (max(box[0], hole[0]), hole[3], min(box[2], hole[2]), box[3])]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def box_distance(box, point):
    x, y = point
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return dx + dy


def centre(shapes):
    boxes = [box for layer, box in shapes]
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) // 2,
            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) // 2)


def read_plan(path):
    cuts = {}
    branches = {}
    new = set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'new':
            new.add(words[1])
        elif words[0] == 'cut':
            cuts.setdefault(words[1], []).append((words[2], words[3]))
        elif words[0] == 'branch':
            branches.setdefault(words[1], []).append((words[2], words[3]))
        else:
            fail(f'plan line {line.strip()}')
    # A pin that was cut and then put back is neither
    for net, pins in list(cuts.items()):
        for pin in list(pins):
            if pin in branches.get(net, []):
                pins.remove(pin)
                branches[net].remove(pin)
    return cuts, branches, new


def prepare(args):
    layers, vias, macros = parse_lef(args.lef)
    head, nets, tail, components = parse_def(args.edited)
    geometry = (layers, vias, ndr_widths(head))
    joints_of_vias = via_layers(vias, layers)
    cuts, branches, new = read_plan(args.plan)
    by_name = {net['name']: net for net in nets}
    for name in list(cuts) + list(branches) + list(new):
        if name not in by_name:
            fail(f'the plan names net {name}, which the edited design lacks')

    # Cut back the wires of the pins that left their nets, and choose a tap on
    # the held wire for each new branch
    route_new = set(new)
    taps = []
    report = []
    for name in sorted(set(cuts) | set(branches)):
        net = by_name[name]
        if name in route_new or not net['elements']:
            if branches.get(name):
                route_new.add(name)
            continue
        shapes = [element_shapes(element, net, geometry) for element in net['elements']]
        nodes_list = [element_nodes(element, joints_of_vias) for element in net['elements']]

        # A spare's tie net that lost pins is routed again whole on the lower
        # layers, since its wire crosses the pins that the used spare now needs
        if re.fullmatch(r'spare_c\d+_tie\d+_net', name) and not any(protected(shape) for shape in shapes):
            report.append(f'reroute {name}: {len(net["elements"])} elements on Metal1 to Metal3')
            net['elements'] = []
            route_new.add(name)
            continue
        removed_pins = [pin_shapes(instance, pin, components, macros) for instance, pin in cuts.get(name, [])]
        new_pins = branches.get(name, [])
        kept_pins = [pin_shapes(instance, pin, components, macros) for instance, pin in net['connections']
                     if (instance, pin) not in new_pins and instance != 'PIN']
        anchors = set()
        net_taps = []
        # One tap a net, at the centre of its new pins, so that the branch makes no loop
        tap_points = [centre(pin_shapes(instance, pin, components, macros)) for instance, pin in new_pins]
        for instance, pin in new_pins[:1]:
            point = (sum(x for x, y in tap_points) // len(tap_points), sum(y for x, y in tap_points) // len(tap_points))
            candidates = []
            for index, element in enumerate(net['elements']):
                if any(connected(shapes[index], removed_pin) for removed_pin in removed_pins):
                    continue
                segment = segment_of(element, net, geometry)
                if segment is not None and abs(segment[2][0] - segment[1][0]) + abs(segment[2][1] - segment[1][1]) >= 3 * TAP_LENGTH:
                    box = [box for shape_layer, box in shapes[index] if shape_layer == segment[0]][0]
                    candidates.append((box_distance(box, point), index, segment))
                    continue
                # A via serves as a tap at its centre, so that the branch ends on a joint
                via = re.match(r'(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$', element)
                if via and via.group(4) in vias and int(via.group(2)) % 10 == 0 and int(via.group(3)) % 10 == 0:
                    x, y = int(via.group(2)), int(via.group(3))
                    for layer, box in shapes[index]:
                        if layer in ('Metal2', 'Metal3'):
                            half = layers[layer]['width'] // 2
                            candidates.append((box_distance(box, point), index, (layer, (x - half, y - half, x + half, y + half))))
            # On a net that loses no pin a wire segment serves better than a
            # via, where the router can leave the branch abutting the via's
            # enclosure without a joint
            segments = [entry for entry in candidates if len(entry[2]) == 3]
            if segments and not removed_pins:
                candidates = segments

            # Besides the taps nearest the new pins, try those nearest each pin
            # that left the net, where a tap can leave no end of held wire open
            tried = sorted(candidates)[:16]
            for removed_pin in removed_pins:
                at = centre(removed_pin)
                nearest = sorted(candidates, key=lambda entry: box_distance(
                    [box for shape_layer, box in shapes[entry[1]] if shape_layer == entry[2][0]][0], at))[:8]
                tried += [entry for entry in nearest if entry not in tried]
            best = None
            for distance, index, segment in tried:
                alive = prune(net['elements'], shapes, nodes_list, kept_pins, anchors | {index}, removed_pins, keep_high=False)
                lost_high = sum(1 for other in range(len(shapes)) if other not in alive and protected(shapes[other]))
                alive = prune(net['elements'], shapes, nodes_list, kept_pins, anchors | {index}, removed_pins, keep_high=True)
                ends = open_ends(nodes_list, alive, kept_pins)
                own = [node for node in ends if node[1] == index]
                # A via whose stack loses its lower via is left joined to its
                # wire only by abutting enclosures, so it serves as no tap
                if len(segment) == 2 and any(
                        other not in alive and nodes_list[other][1] is None
                        and set(node[1:] for node in nodes_list[other][0]) & set(node[1:] for node in nodes_list[index][0])
                        for other in range(len(shapes))):
                    continue
                if len(segment) == 3 and (len(own) == 2 or any(node[0][1] % 10 or node[0][2] % 10 for node in own)):
                    continue
                cost = (len(ends) - len(own), lost_high, distance)
                if best is None or cost < best[0]:
                    best = (cost, index, segment, distance, lost_high, own)
            if best is None:
                fail(f'net {name} has no Metal2 or Metal3 wire to tap for {instance}/{pin}')
            cost, index, segment, distance, lost_high, own = best
            anchors.add(index)
            if len(segment) == 3 and own:
                # Tap the segment at its open end, so that the branch joins it there
                layer, x, y = own[0][0]
                half = (geometry[2].get((net['ndr'], layer)) or layers[layer]['width']) // 2
                segment = (layer, (x - half, y - half, x + half, y + half))
            if len(segment) == 2:
                layer, box = segment
                tap = (layer, box, 'B')
            else:
                layer, (x0, y0), (x1, y1) = segment
                half = (geometry[2].get((net['ndr'], layer)) or layers[layer]['width']) // 2
                if y0 == y1:
                    low, high = sorted((x0, x1))
                    at = min(max(point[0], low + TAP_LENGTH), high - TAP_LENGTH) // 10 * 10
                    tap = (layer, (at - TAP_LENGTH // 2, y0 - half, at + TAP_LENGTH // 2, y0 + half), 'H')
                else:
                    low, high = sorted((y0, y1))
                    at = min(max(point[1], low + TAP_LENGTH), high - TAP_LENGTH) // 10 * 10
                    tap = (layer, (x0 - half, at - TAP_LENGTH // 2, x0 + half, at + TAP_LENGTH // 2), 'V')
            net_taps.append({'net': name, 'element': index, 'tap': tap, 'pin': f'{instance}/{pin}', 'distance': distance})
            report.append(f'tap {name} for {" ".join(f"{i}/{p}" for i, p in new_pins)} on {layer} element {index}, {distance / 1000:.1f} um away'
                          + (f', leaving {lost_high} elements above Metal3 dangling' if lost_high else ''))
        alive = prune(net['elements'], shapes, nodes_list, kept_pins, anchors, removed_pins, keep_high=True)

        # A held wire that still runs over a pin which left the net would block
        # that pin's new wire: route such a net again whole, if it lies below Metal4
        over = any(connected([shape for shape in shapes[index] if shape[0] == 'Metal2'],
                             [('Metal2', box) for pin in removed_pins for layer, box in pin])
                   for index in alive)
        if over and not any(protected(shape) for shape in shapes):
            report.append(f'reroute {name}: its wire runs over a pin that left it')
            net['elements'] = []
            route_new.add(name)
            continue
        removed = [index for index in range(len(shapes)) if index not in alive]
        for index in removed:
            report.append(f'cut {name} element {index}: {net["elements"][index]}')
        for index in alive:
            for removed_pin in removed_pins:
                if connected([shape for shape in shapes[index] if shape[0] == 'Metal1'], removed_pin):
                    fail(f'net {name} keeps element {index} ({net["elements"][index]}) on a pin that left it')
        net['elements'] = [element for index, element in enumerate(net['elements']) if index in alive]
        renumber = {old: new_index for new_index, old in enumerate(sorted(alive))}
        for tap in net_taps:
            tap['element'] = renumber[tap['element']]
        taps.extend(net_taps)

    # Write the pruned design
    with open(args.pruned, 'w') as out:
        out.write(head)
        out.write(f'NETS {len(nets)} ;\n')
        for net in nets:
            write_net(net, out)
        out.write(tail)

    # Window of the change
    points = []
    for tap in taps:
        points.extend([tap['tap'][1][:2], tap['tap'][1][2:]])
    for name in route_new:
        for instance, pin in by_name[name]['connections']:
            if instance != 'PIN':
                points.append(centre(pin_shapes(instance, pin, components, macros)))
    for name, pins in branches.items():
        for instance, pin in pins:
            points.append(centre(pin_shapes(instance, pin, components, macros)))
    window = (min(p[0] for p in points) - WINDOW_MARGIN, min(p[1] for p in points) - WINDOW_MARGIN,
              max(p[0] for p in points) + WINDOW_MARGIN, max(p[1] for p in points) + WINDOW_MARGIN)
    die = [int(value) for value in re.search(r'DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)', head).groups()]
    window = (max(window[0], die[0]), max(window[1], die[1]), min(window[2], die[2]), min(window[3], die[3]))

    # Blockages: every held shape on the layers that the change may use, in the
    # window, with a gap in each tapped segment for its tap
    keepouts = {}
    for tap in taps:
        layer, (x0, y0, x1, y1), kind = tap['tap']
        keepouts.setdefault(tap['net'], []).append(
            (layer, (x0 - TAP_GAP, y0 - TAP_GAP, x1 + TAP_GAP, y1 + TAP_GAP), kind))
    blockages = []
    tap_cover = {}
    for net in nets:
        for index, element in enumerate(net['elements']):
            for layer, box in element_shapes(element, net, geometry):
                if layer not in LOW_METALS + LOW_CUTS or not touches(box, window):
                    continue
                pieces = [box]
                for keep_layer, keep, kind in keepouts.get(net['name'], []):
                    if layer != keep_layer:
                        continue
                    inside = [intersection(piece, keep) for piece in pieces]
                    tap_cover.setdefault((net['name'], keep), []).extend(part for part in inside if part)
                    pieces = [part for piece in pieces for part in subtract(piece, keep)]
                for piece in pieces:
                    blockages.append((layer, piece))
    # Keep the router inside the window, clear of the ports along the die's edges
    inner = (die[0] + 5000, die[1] + 5000, die[2] - 5000, die[3] - 5000)
    for layer in LOW_METALS:
        for box in ((inner[0], inner[1], window[0], inner[3]), (window[2], inner[1], inner[2], inner[3]),
                    (max(window[0], inner[0]), inner[1], min(window[2], inner[2]), window[1]),
                    (max(window[0], inner[0]), window[3], min(window[2], inner[2]), inner[3])):
            if box[2] > box[0] and box[3] > box[1]:
                blockages.append((layer, box))

    # Scratch design: the route nets only, each branch with its taps as pins
    scratch_head = head
    pins_match = re.search(r'\nPINS (\d+) ;\n(.*?)\nEND PINS', head, re.S)
    pin_lines = []
    route_nets = []
    for name in sorted(route_new):
        pins = [c for c in by_name[name]['connections'] if c[0] != 'PIN']
        # A tie net left with its tie cell alone needs no wire
        if len(pins) < 2:
            report.append(f'unrouted {name}: {len(pins)} pin left')
            continue
        route_nets.append((name, pins, [], by_name[name]))
    branch_names = {}
    for number, name in enumerate(sorted(set(tap['net'] for tap in taps))):
        branch = f'eco_branch_{number}'
        branch_names[branch] = name
        pins = branches[name]
        tap_pins = []
        tap_boxes = set()
        for tap_number, tap in enumerate(taps):
            if tap['net'] != name or tap['tap'] in tap_boxes:
                continue
            tap_boxes.add(tap['tap'])
            layer, box, kind = tap['tap']
            pin_name = f'eco_tap_{tap_number}'
            cx, cy = (box[0] + box[2]) // 10 * 5, (box[1] + box[3]) // 10 * 5
            # The pin covers the held wire within the tap's gap too, so that no other net takes it
            keep = (box[0] - TAP_GAP, box[1] - TAP_GAP, box[2] + TAP_GAP, box[3] + TAP_GAP)
            shapes_text = ''.join(f'\n        + LAYER {layer} ( {part[0] - cx} {part[1] - cy} ) ( {part[2] - cx} {part[3] - cy} )'
                                  for part in [box] + tap_cover.get((name, keep), []))
            pin_lines.append(f'    - {pin_name} + NET {branch} + DIRECTION INOUT + USE SIGNAL\n'
                             f'      + PORT{shapes_text}\n'
                             f'        + FIXED ( {cx} {cy} ) N ;')
            tap_pins.append(pin_name)
        route_nets.append((branch, pins, tap_pins, by_name[name]))
    # Halos round the near-critical nets and the clock nets, whose coupling
    # to new wires the global routes do not foretell
    if args.protect:
        protect = {line.split()[0] for line in open(args.protect) if line.strip() and not line.startswith('#')}
        missing = sorted(protect - set(by_name))
        if missing:
            fail(f'the protected nets {" ".join(missing[:5])} are not in the edited design')
        clears = []
        for name, pins, tap_pins, original in route_nets:
            for instance, pin in pins:
                for layer, box in pin_shapes(instance, pin, components, macros):
                    clears.append((box[0] - HALO_CLEAR, box[1] - HALO_CLEAR, box[2] + HALO_CLEAR, box[3] + HALO_CLEAR))
        for tap in taps:
            box = tap['tap'][1]
            clears.append((box[0] - HALO_CLEAR, box[1] - HALO_CLEAR, box[2] + HALO_CLEAR, box[3] + HALO_CLEAR))
        buckets = {}
        for index, clear in enumerate(clears):
            for bx in range(clear[0] // BUCKET, clear[2] // BUCKET + 1):
                for by in range(clear[1] // BUCKET, clear[3] // BUCKET + 1):
                    buckets.setdefault((bx, by), []).append(index)
        halo_count = {'protected': 0, 'clock': 0}
        for net in nets:
            if net['name'] in protect:
                halo, kind = PROTECT_HALO, 'protected'
            elif re.search(r'\+\s*USE\s+CLOCK\b', net['header']):
                halo, kind = CLOCK_HALO, 'clock'
            else:
                continue
            for element in net['elements']:
                for layer, box in element_shapes(element, net, geometry):
                    if layer not in HALO_LAYERS or not touches(box, window):
                        continue
                    grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                    pieces = [grown]
                    near = {index for bx in range(grown[0] // BUCKET, grown[2] // BUCKET + 1)
                            for by in range(grown[1] // BUCKET, grown[3] // BUCKET + 1) for index in buckets.get((bx, by), ())}
                    for index in sorted(near):
                        pieces = [part for piece in pieces for part in subtract(piece, clears[index])]
                    blockages.extend((layer, piece) for piece in pieces)
                    halo_count[kind] += len(pieces)
        report.append(f'halos: {len(protect)} protected nets, {halo_count["protected"]} halo blockages round them '
                      f'and {halo_count["clock"]} round clock nets')
        print(f'halos: {len(protect)} protected nets, {halo_count["protected"]} halo blockages, '
              f'{halo_count["clock"]} round clock nets, {len(clears)} clearances')
    pins_text = pins_match.group(2) + ('\n' + '\n'.join(pin_lines) if pin_lines else '')
    count = int(pins_match.group(1)) + len(pin_lines)
    scratch_head = scratch_head.replace(pins_match.group(0), f'\nPINS {count} ;\n{pins_text}\nEND PINS')
    block_match = re.search(r'\nBLOCKAGES (\d+) ;\n(.*?)\nEND BLOCKAGES', scratch_head, re.S)
    block_lines = [f'    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;' for layer, box in blockages]
    scratch_head = scratch_head.replace(block_match.group(0),
        f'\nBLOCKAGES {int(block_match.group(1)) + len(block_lines)} ;\n{block_match.group(2)}\n' + '\n'.join(block_lines) + '\nEND BLOCKAGES')
    with open(args.scratch, 'w') as out:
        out.write(scratch_head)
        out.write(f'NETS {len(route_nets)} ;\n')
        for name, pins, tap_pins, original in route_nets:
            connections = ' '.join(f'( {instance} {pin} )' for instance, pin in pins)
            connections += ''.join(f' ( PIN {pin} )' for pin in tap_pins)
            use = re.search(r'\+\s*USE\s+(\S+)', original['header'])
            line = f'    - {name} {connections} + USE {use.group(1) if use else "SIGNAL"}'
            if original['ndr']:
                line += f' + NONDEFAULTRULE {original["ndr"]}'
            out.write(line + ' ;\n')
        out.write(tail)
    with open(args.branches, 'w') as out:
        for branch, name in sorted(branch_names.items()):
            out.write(f'{branch} {name}\n')
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print(f'held wires: {len(route_new)} new nets, {len(branch_names)} tapped nets with {len(taps)} taps, '
          f'{sum(1 for line in report if line.startswith("cut "))} elements cut, {len(blockages)} blockages, '
          f'window {window[0] / 1000:.1f} {window[1] / 1000:.1f} {window[2] / 1000:.1f} {window[3] / 1000:.1f} um')


def splice(args):
    head, nets, tail, components = parse_def(args.pruned)
    routed_head, routed_nets, routed_tail, routed_components = parse_def(args.routed)
    branch_names = dict(line.split() for line in open(args.branches) if line.strip())
    added = {}
    for net in routed_nets:
        name = branch_names.get(net['name'], net['name'])
        if sum(1 for instance, pin in net['connections'] if instance != 'PIN') + \
                sum(1 for instance, pin in net['connections'] if instance == 'PIN') < 2:
            continue
        if not net['elements']:
            fail(f'the router left net {net["name"]} unrouted')
        added.setdefault(name, []).extend(net['elements'])
    by_name = {net['name']: net for net in nets}
    for name, elements in added.items():
        if name not in by_name:
            fail(f'routed net {name} is not in the design')
        by_name[name]['elements'].extend(elements)
    with open(args.out, 'w') as out:
        out.write(head)
        out.write(f'NETS {len(nets)} ;\n')
        for net in nets:
            write_net(net, out)
        out.write(tail)
    print(f'held wires: spliced {sum(len(e) for e in added.values())} routed elements into {len(added)} nets')


# Compare the wiring of two designs layer by layer
def compare(args):
    layers, vias, macros = parse_lef(args.lef)
    before_head, before, _, _ = parse_def(args.before)
    after_head, after, _, _ = parse_def(args.after)
    geometry_before = (layers, vias, ndr_widths(before_head))
    geometry_after = (layers, vias, ndr_widths(after_head))
    old = {net['name']: net for net in before}
    counts = {}
    touched = 0
    for net in after:
        previous = old.get(net['name'])
        old_elements = previous['elements'] if previous else []
        if previous and previous['elements'] == net['elements']:
            continue
        touched += 1
        old_shapes = {}
        for element in old_elements:
            for layer, box in element_shapes(element, previous, geometry_before):
                old_shapes[(layer, box)] = old_shapes.get((layer, box), 0) + 1
        new_shapes = {}
        for element in net['elements']:
            for layer, box in element_shapes(element, net, geometry_after):
                new_shapes[(layer, box)] = new_shapes.get((layer, box), 0) + 1
        for key in set(old_shapes) | set(new_shapes):
            difference = new_shapes.get(key, 0) - old_shapes.get(key, 0)
            if difference:
                entry = counts.setdefault(key[0], [0, 0])
                entry[0 if difference > 0 else 1] += abs(difference)
    print(f'wiring: {touched} nets changed')
    changed_high = []
    for layer in sorted(counts):
        print(f'wiring: {layer:10s} {counts[layer][0]:5d} shapes added {counts[layer][1]:5d} removed')
        if layer not in LOW_METALS + LOW_CUTS:
            changed_high.append(layer)
    if args.masks:
        routing = [name for name, layer in layers.items() if layer['type'] in ('ROUTING', 'CUT')
                   and name not in ('Cont',)]
        with open(args.masks, 'w') as out:
            out.write('# Masks of the change against its start, generated by flow/lib/held_wires.py compare\n')
            out.write(f'# {touched} nets changed; cells and every layer below Metal1 are as in the start\n')
            out.write('# layer status shapes_added shapes_removed\n')
            for name in routing:
                added, removed = counts.get(name, [0, 0])
                out.write(f'{name} {"changed" if added or removed else "unchanged"} {added} {removed}\n')
    if changed_high:
        print(f'WIRING FAIL: layers above Metal3 changed: {" ".join(changed_high)}')
        sys.exit(1)
    print('WIRING PASS: only Metal1 to Metal3 and Via1 to Via2 changed')


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)
step = commands.add_parser('prepare')
step.add_argument('--edited', required=True)
step.add_argument('--plan', required=True)
step.add_argument('--lef', action='append', required=True)
step.add_argument('--pruned', required=True)
step.add_argument('--scratch', required=True)
step.add_argument('--branches', required=True)
step.add_argument('--report', required=True)
step.add_argument('--protect')
step = commands.add_parser('splice')
step.add_argument('--pruned', required=True)
step.add_argument('--routed', required=True)
step.add_argument('--branches', required=True)
step.add_argument('--out', required=True)
step = commands.add_parser('compare')
step.add_argument('--masks')
step.add_argument('--before', required=True)
step.add_argument('--after', required=True)
step.add_argument('--lef', action='append', required=True)
args = parser.parse_args()
{'prepare': prepare, 'splice': splice, 'compare': compare}[args.command](args)
