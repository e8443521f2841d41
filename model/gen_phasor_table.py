#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ddm_model import PHASOR_TABLE  # noqa: E402

RTL = pathlib.Path(__file__).resolve().parent.parent / 'rtl' / 'ddm_phasor.sv'
BEGIN = '// QUARTER-WAVE TABLE, written by model/gen_phasor_table.py'
END = '// END OF TABLE'


def table_lines(indent):
    lines = [
        f'{indent}function automatic logic [12:0] quarter_wave(input logic [8:0] index);',
        f'{indent}  case (index)',
    ]
    for index, value in enumerate(PHASOR_TABLE):
        lines.append(f"{indent}    9'd{index}: quarter_wave = 13'd{value};")
    lines += [
        f"{indent}    default: quarter_wave = 13'd0;",
        f'{indent}  endcase',
        f'{indent}endfunction',
    ]
    return lines


def rewrite(text):
    lines = text.split('\n')
    begin = next(n for n, line in enumerate(lines) if line.strip() == BEGIN)
    end = next(n for n, line in enumerate(lines) if n > begin and line.strip() == END)
    indent = lines[begin][:len(lines[begin]) - len(lines[begin].lstrip())]
    return '\n'.join(lines[:begin + 1] + table_lines(indent) + lines[end:])


def main():
    parser = argparse.ArgumentParser(
        description='Write the quarter-wave table of the reference model into rtl/ddm_phasor.sv, '
                    'between its two marker lines.')
    parser.add_argument('--check', action='store_true',
                        help='leave the file alone and exit 1 if its table differs from the model')
    parser.add_argument('--file', type=pathlib.Path, default=RTL)
    args = parser.parse_args()

    if len(PHASOR_TABLE) != 257 or max(PHASOR_TABLE) > 8191 or min(PHASOR_TABLE) < 0:
        sys.exit('phasor table of the model is out of range')

    text = args.file.read_text()
    updated = rewrite(text)
    if args.check:
        if updated != text:
            print(f'{args.file}: quarter-wave table differs from the model')
            sys.exit(1)
        return
    if updated != text:
        args.file.write_text(updated)


if __name__ == '__main__':
    main()
