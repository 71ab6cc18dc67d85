#!/usr/bin/env python3
"""Write a copy of a placed DEF with one fault for the floorplan check."""

import argparse
import re
import sys

PIN_START = re.compile(r'^\s+- (\S+) \+ NET ')
FIXED = re.compile(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)')
LAYER = re.compile(r'\+ LAYER (M\d+) ')
COMPONENT = re.compile(r'^(\s+- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$')


def pin_span(lines, pin):
    """First and last line of a pin's entry in the PINS section."""
    inside = False
    for index, line in enumerate(lines):
        if line.startswith('PINS '):
            inside = True
        elif line.startswith('END PINS'):
            break
        elif inside:
            match = PIN_START.match(line)
            if match and match.group(1) == pin:
                end = index
                while not lines[end].rstrip().endswith(';'):
                    end += 1
                return index, end
    sys.exit(f'pin {pin} is not in the DEF')


def component(lines, name):
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match and match.group(2) == name:
            return index, match
    sys.exit(f'component {name} is not in the DEF')


def set_component(lines, name, x=None, y=None, orient=None):
    index, match = component(lines, name)
    x = int(match.group(4)) if x is None else x
    y = int(match.group(5)) if y is None else y
    orient = match.group(7) if orient is None else orient
    lines[index] = f'{match.group(1)}{x} {y}{match.group(6)}{orient}{match.group(8)}\n'


def die_size(lines):
    for line in lines:
        match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            return [int(value) for value in match.groups()]
    sys.exit('the DEF has no DIEAREA')


def sram_size(lef):
    with open(lef) as file:
        match = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', file.read())
    if not match:
        sys.exit(f'{lef} has no SIZE')
    return round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000)


def sram_name(lines, lane, kind, bank):
    pattern = re.compile(rf'u_lane{lane}\.u_{kind}_ram{bank}\.')
    for line in lines:
        match = COMPONENT.match(line)
        if match and pattern.search(match.group(2)):
            return match.group(2)
    sys.exit(f'no {kind} SRAM of lane {lane} bank {bank} in the DEF')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('output')
    parser.add_argument('--sram-lef', help='LEF of the SRAM, for its size')
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument('--pin-to', nargs=2, metavar=('PIN', 'OTHER'),
                       help='give PIN the layer, shape and place of OTHER, a pin on another edge')
    fault.add_argument('--other-layer', metavar='PIN', help='put PIN on a layer two above (two below from M6)')
    fault.add_argument('--slide-pin', nargs=2, metavar=('PIN', 'SHARE'),
                       help='move PIN along its edge by SHARE of the edge length')
    fault.add_argument('--orient', nargs=2, metavar=('INSTANCE', 'ORIENT'), help='turn an instance (DEF names)')
    fault.add_argument('--pin-channel', nargs=3, metavar=('LANE', 'BANK', 'UM'),
                       help='move the filter SRAM of a bank so that its pin channel is UM wide')
    fault.add_argument('--bank-channel', nargs=2, metavar=('LANE', 'UM'),
                       help="move a lane's bank 1 so that the channel below its bank 0 is UM high")
    fault.add_argument('--drop-blockage', type=int, metavar='INDEX', help='remove a blockage, counted from 0')
    fault.add_argument('--shift-row', nargs=2, metavar=('ROW', 'DBU'), help='move a row east by DBU')
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.readlines()

    if args.pin_to:
        pin, other = args.pin_to
        first, last = pin_span(lines, pin)
        other_first, other_last = pin_span(lines, other)
        lines[first + 1:last + 1] = lines[other_first + 1:other_last + 1]
    elif args.other_layer:
        first, last = pin_span(lines, args.other_layer)
        for index in range(first, last + 1):
            match = LAYER.search(lines[index])
            if match:
                number = int(match.group(1)[1:])
                number = number + 2 if number + 2 <= 7 else number - 2
                lines[index] = lines[index].replace(f'LAYER {match.group(1)} ', f'LAYER M{number} ')
    elif args.slide_pin:
        pin, share = args.slide_pin[0], float(args.slide_pin[1])
        x0, y0, x1, y1 = die_size(lines)
        first, last = pin_span(lines, pin)
        for index in range(first, last + 1):
            match = FIXED.search(lines[index])
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                # On the west or east edge the pin slides north, else east
                if x <= x0 + 100 or x >= x1 - 100:
                    y += round(share * (y1 - y0))
                else:
                    x += round(share * (x1 - x0))
                lines[index] = FIXED.sub(f'+ {match.group(1)} ( {x} {y} ) {match.group(4)}', lines[index])
    elif args.orient:
        set_component(lines, args.orient[0], orient=args.orient[1])
    elif args.pin_channel:
        lane, bank, width = args.pin_channel[0], args.pin_channel[1], round(float(args.pin_channel[2]) * 1000)
        sram_width, _ = sram_size(args.sram_lef)
        state = component(lines, sram_name(lines, lane, 'state', bank))[1]
        filter_name = sram_name(lines, lane, 'filter', bank)
        state_x = int(state.group(4))
        filter_x = int(component(lines, filter_name)[1].group(4))
        x = state_x + sram_width + width if filter_x > state_x else state_x - width - sram_width
        set_component(lines, filter_name, x=x)
    elif args.bank_channel:
        lane, height = args.bank_channel[0], round(float(args.bank_channel[1]) * 1000)
        _, sram_height = sram_size(args.sram_lef)
        upper_y = int(component(lines, sram_name(lines, lane, 'state', 0))[1].group(5))
        for kind in ('state', 'filter'):
            set_component(lines, sram_name(lines, lane, kind, 1), y=upper_y - height - sram_height)
    elif args.drop_blockage is not None:
        start = next(index for index, line in enumerate(lines) if line.startswith('BLOCKAGES '))
        count = int(lines[start].split()[1])
        if args.drop_blockage >= count:
            sys.exit(f'the DEF has {count} blockages')
        del lines[start + 1 + args.drop_blockage]
        lines[start] = f'BLOCKAGES {count - 1} ;\n'
    elif args.shift_row:
        row, shift = args.shift_row[0], int(args.shift_row[1])
        for index, line in enumerate(lines):
            match = re.match(rf'^ROW {re.escape(row)} (\S+) (-?\d+) ', line)
            if match:
                x = int(match.group(2)) + shift
                lines[index] = line.replace(f'ROW {row} {match.group(1)} {match.group(2)} ',
                                            f'ROW {row} {match.group(1)} {x} ', 1)
                break
        else:
            sys.exit(f'row {row} is not in the DEF')

    with open(args.output, 'w') as file:
        file.writelines(lines)


if __name__ == '__main__':
    main()
