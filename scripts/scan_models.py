#!/usr/bin/env python3
# ===========================================================================
# scan_models.py : cell models for a netlist, from Liberty
# ===========================================================================

import argparse
import glob
import gzip
import os
import re
import sys

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
TOKEN = re.compile(r'\s*([A-Za-z_][\w]*|[01]|[!*&+|^()\'])')


def fail(message):
    print(f"scan_models: FAIL: {message}")
    sys.exit(1)


def cells_in_netlist(path):
    text = open(path).read()
    module_names = set(re.findall(r'^\s*module\s+(\w+)', text, re.M))
    used = set(re.findall(r'^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(', text, re.M))
    used -= module_names | {'module', 'input', 'output', 'inout', 'wire', 'assign'}
    return used


def read_cell_texts(paths, wanted):
    texts = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            current = None
            lines = []
            for line in handle:
                match = CELL_START.match(line)
                if match:
                    if current:
                        texts.setdefault(current, ''.join(lines))
                    current = match.group(1) if match.group(1) in wanted else None
                    lines = []
                if current:
                    lines.append(line)
            if current:
                texts.setdefault(current, ''.join(lines))
    return texts


def group_body(text, start):
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[text.index('{', start) + 1:position]
    fail("unbalanced braces in Liberty")


def groups(text, kind):
    found = []
    for match in re.finditer(r'(?<![\w])' + kind + r'\s*\(([^)]*)\)\s*\{', text):
        names = [name.strip().strip('"') for name in match.group(1).split(',')]
        found.append((names, group_body(text, match.start())))
    return found


def attribute(body, name):
    match = re.search(r'(?<![\w])' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


# Liberty Boolean to SystemVerilog, with juxtaposition read as AND
def expression(text, cell):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{cell}: cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token not in ('*', '&', '+', '|', '^', ')', "'")
        if previous_operand and operand_start:
            out.append('&')
        if token == "'":
            fail(f"{cell}: postfix negation in '{text}' is not handled")
        out.append({'!': '~', '*': '&', '+': '|', '0': "1'b0", '1': "1'b1"}.get(token, token))
        previous_operand = token not in ('!', '*', '&', '+', '|', '^', '(')
    return ' '.join(out)


def model(cell, text):
    pins = []
    for names, body in groups(text, 'pin'):
        direction = attribute(body, 'direction')
        if direction in ('input', 'output'):
            pins.append((names[0], direction, attribute(body, 'function'), body))
    ports = ',\n'.join(f"  {direction} logic {name}" for name, direction, _, _ in pins)
    lines = [f"module {cell} (", ports, ");", ""]

    flops = groups(text, 'ff')
    latches = groups(text, 'latch')
    gating = attribute(text, 'clock_gating_integrated_cell')

    if gating:
        if gating != 'latch_posedge_precontrol':
            fail(f"{cell}: clock gate style {gating} is not handled")
        role = {}
        for name, _, _, body in pins:
            for key in ('clock', 'enable', 'test', 'out'):
                if re.search(rf'clock_gate_{key}_pin\s*:\s*true', body):
                    role.setdefault(key, []).append(name)
        if 'test' not in role:
            role['test'] = ["1'b0"]
        if not all(key in role for key in ('clock', 'enable', 'out')):
            fail(f"{cell}: clock gate pins not found")
        clock = role['clock'][0]
        lines += [
            "  logic enable_latched;",
            "",
            "  always_latch begin",
            f"    if (!{clock}) begin",
            f"      enable_latched = {role['enable'][0]} | {role['test'][0]};",
            "    end",
            "  end",
            "",
            f"  assign {role['out'][0]} = {clock} & enable_latched;",
        ]
        return '\n'.join(lines + ["", "endmodule", ""])

    for names, body in flops:
        state, inverse = names[0], names[1]
        clocked = attribute(body, 'clocked_on')
        edge = 'posedge'
        if clocked.startswith('!'):
            edge = 'negedge'
            clocked = clocked[1:].strip('() ')
        if not re.fullmatch(r'\w+', clocked):
            fail(f"{cell}: clock '{clocked}' is not a pin")
        next_state = expression(attribute(body, 'next_state'), cell)
        clear = attribute(body, 'clear')
        preset = attribute(body, 'preset')
        events = [f"{edge} {clocked}"]
        lines += [f"  logic {state};", f"  logic {inverse};", ""]
        if clear:
            lines.append(f"  wire clear_active  = {expression(clear, cell)};")
            events.append("posedge clear_active")
        if preset:
            lines.append(f"  wire preset_active = {expression(preset, cell)};")
            events.append("posedge preset_active")
        if clear or preset:
            lines.append("")
        lines.append(f"  always_ff @({' or '.join(events)}) begin")
        branch = "if"
        if clear:
            lines += [f"    {branch} (clear_active) begin", f"      {state} <= 1'b0;", "    end"]
            branch = "else if"
        if preset:
            lines += [f"    {branch} (preset_active) begin", f"      {state} <= 1'b1;", "    end"]
            branch = "else if"
        if branch == "if":
            lines.append(f"    {state} <= {next_state};")
        else:
            lines += ["    else begin", f"      {state} <= {next_state};", "    end"]
        lines += ["  end", "", f"  assign {inverse} = ~{state};"]

    for names, body in latches:
        state, inverse = names[0], names[1]
        enable = expression(attribute(body, 'enable'), cell)
        data = expression(attribute(body, 'data_in'), cell)
        if attribute(body, 'clear') or attribute(body, 'preset'):
            fail(f"{cell}: latch with clear or preset is not handled")
        lines += [f"  logic {state};", f"  logic {inverse};", "",
                  "  always_latch begin", f"    if ({enable}) begin",
                  f"      {state} = {data};", "    end", "  end", "",
                  f"  assign {inverse} = ~{state};"]

    if attribute(text, 'statetable') or re.search(r'statetable\s*\(', text):
        fail(f"{cell}: state table is not handled")

    for name, direction, function, _ in pins:
        if direction == 'output':
            if function is None:
                fail(f"{cell}: output {name} has no function")
            lines.append(f"  assign {name} = {expression(function, cell)};")
    return '\n'.join(lines + ["", "endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--liberty', nargs='+', required=True,
                        help='Liberty files or glob patterns')
    parser.add_argument('--skip', nargs='*', default=[],
                        help='cells modelled elsewhere (macros)')
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        fail("no Liberty files found")

    wanted = cells_in_netlist(arguments.netlist) - set(arguments.skip)
    texts = read_cell_texts(paths, wanted)

    # Physical cells have no pins and no Liberty view
    netlist = open(arguments.netlist).read()
    output = []
    for cell in sorted(wanted):
        if cell in texts:
            output.append(model(cell, texts[cell]))
        elif re.search(rf'^\s*{cell}\s+\S+\s*\(\s*\)\s*;', netlist, re.M) and \
                not re.search(rf'^\s*{cell}\s+\S+\s*\(\s*\.', netlist, re.M):
            output.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no Liberty view of {cell}")

    banner = "// " + "=" * 75
    with open(arguments.out, 'w') as handle:
        handle.write(f"{banner}\n// {os.path.basename(arguments.out)} : cell models generated from Liberty\n{banner}\n\n")
        handle.write('\n'.join(output))
    print(f"scan_models: {len(output)} cells from {len(paths)} Liberty files")


if __name__ == '__main__':
    main()
