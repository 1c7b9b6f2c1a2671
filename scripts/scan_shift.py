#!/usr/bin/env python3
# usage: scripts/scan_shift.py tile [--db ODB]
#        scripts/scan_shift.py top [--db ODB] [--tile-db ODB]
import argparse
import glob
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, 'scripts', 'scan'))

import chains  # noqa: E402
import liberty  # noqa: E402
import netlist  # noqa: E402

LEVELS = {
    'tile': {'module': 'irc_tile', 'db': 'build/tile/final/irc_tile.odb', 'chains': 4},
    'top': {'module': 'irc_top', 'db': 'build/top/final/irc_top.odb', 'chains': 32},
}
LIBERTY_FAMILIES = {'AO': '211120', 'INVBUF': '220122', 'OA': '211120', 'SEQ': '220123', 'SIMPLE': '211120'}
VT_TAGS = ('L', 'R', 'SL')
CLOCK_GATE_MODEL = 'tb/models/ICGx1_ASAP7_75t_R.v'
SYNCHRONIZERS = ('irc_sync', 'irc_reset_sync')
FIRST_STAGE = 'stage1'
COMPARE_MARGIN = 64
THREADS = 4


class Failure(Exception):
    pass


def run(command, log, timeout, env=None, cwd=ROOT):
    start = time.time()
    with open(log, 'w') as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   env=env, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f'{command[0]} timed out after {timeout} s (log {relative(log)})')
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if status != 0:
        with open(log) as handle:
            tail = ''.join(handle.readlines()[-15:])
        raise Failure(f'{command[0]} exit status {status} (log {relative(log)})\n{tail}')
    return time.time() - start


def relative(path):
    return os.path.relpath(path, ROOT)


def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise Failure(f'not found: {" ".join(missing)}')


def liberty_files():
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        raise Failure('FLOW_HOME is not set')
    directory = os.path.join(flow_home, 'platforms', 'asap7', 'lib', 'NLDM')
    files = []
    for vt in VT_TAGS:
        for family, date in LIBERTY_FAMILIES.items():
            found = glob.glob(os.path.join(directory, f'asap7sc7p5t_{family}_{vt}VT_TT_nldm_{date}.lib*'))
            if len(found) != 1:
                raise Failure(f'{len(found)} Liberty files for {family} {vt}VT in {directory}')
            files.extend(found)
    return files


def write_netlist(database, module, build):
    if not os.path.isfile(database):
        raise Failure(f'database {database} not found')
    path = os.path.join(build, f'{module}.v')
    if os.path.exists(path):
        os.remove(path)
    env = dict(os.environ, SCAN_DB=os.path.abspath(database), SCAN_NETLIST=path)
    seconds = run(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit',
                   os.path.join(ROOT, 'scripts', 'scan', 'write_netlist.tcl')],
                  os.path.join(build, f'write_{module}.log'), 1800, env=env)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f'openroad wrote no netlist from {database}')
    try:
        modules = netlist.read(path)
    except netlist.ParseError as error:
        raise Failure(str(error))
    if list(modules) != [module]:
        raise Failure(f'{relative(path)} holds {sorted(modules)}, expected {module} alone')
    print(f'netlist {relative(path)} from {database}: {len(modules[module].instances)} instances, {seconds:.0f} s')
    return path, modules[module]


def synchronizer_pattern():
    for module in SYNCHRONIZERS:
        path = os.path.join(ROOT, 'rtl', f'{module}.sv')
        with open(path) as handle:
            if not re.search(rf'\b{FIRST_STAGE}\b', handle.read()):
                raise Failure(f'{relative(path)} has no register {FIRST_STAGE}')
    names = set()
    instance = re.compile(r'^\s*(?:' + '|'.join(SYNCHRONIZERS) + r')\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(', re.M | re.S)
    for path in glob.glob(os.path.join(ROOT, 'rtl', '*.sv')):
        with open(path) as handle:
            names.update(instance.findall(handle.read()))
    if not names:
        raise Failure('no synchronizer instance found in rtl/')
    return re.compile(r'(?:^|[./])(?:' + '|'.join(sorted(names)) + rf')[./]{FIRST_STAGE}(?:\[\d+\])?(?:[$_.]|$)')


def trace_level(module, cells, blocks, expected_chains, synchronizer, build):
    level = chains.Level(module, cells, blocks)
    if level.errors:
        raise Failure(f'{module.name}: ' + '; '.join(level.errors[:5]) +
                      (f' and {len(level.errors) - 5} more' if len(level.errors) > 5 else ''))
    for port in ('scan_in', 'scan_out'):
        width = len(module.expand(port)) if port in module.ports else 0
        if width != expected_chains:
            raise Failure(f'{module.name} has {width} {port} bits, expected {expected_chains}')

    claimed = {}
    level.chains = [level.trace(index, claimed) for index in range(expected_chains)]
    with open(os.path.join(build, f'{module.name}_chains.txt'), 'w') as handle:
        for chain in level.chains:
            for position, element in enumerate(chain.elements):
                handle.write(f'{chain.index} {position} {element}\n')

    for chain in level.chains:
        if chain.error is not None:
            continue
        if chain.length == 0:
            chain.problems.append('holds no flop')
        if chain.clock_stop is not None:
            chain.problems.append(chain.clock_stop)
        if len(chain.domains - {None}) > 1:
            chain.problems.append(f'mixes clocks {", ".join(sorted(chain.domains - {None}))}')
        if chain.last is not None and synchronizer.search(chain.last):
            chain.problems.append(f'ends on synchronizer first stage {chain.last}')

    scan_flops = level.scan_flops()
    level.orphans = [module.instances[index].name for index in scan_flops if index not in claimed]
    level.orphan_blocks = [f'{module.instances[index].name}/{chain}'
                           for index, chain in level.block_chains() if (index, chain) not in claimed]
    level.scan_flop_count = len(scan_flops)
    level.synchronizer_flops = [instance.name for instance in module.instances
                                if synchronizer.search(instance.name)]
    return level


def write_models(cells_used, build):
    files = liberty_files()
    library = os.path.join(build, 'cells.v')
    script = ' '.join(f'read_liberty -ignore_miss_func {path};' for path in files)
    run(['yosys', '-q', '-p', f'{script} write_verilog -noattr {library}'],
        os.path.join(build, 'yosys.log'), 600)
    with open(library) as handle:
        modelled = set(re.findall(r'^module\s+(\S+?)\s*\(', handle.read(), re.M))

    with open(os.path.join(ROOT, CLOCK_GATE_MODEL)) as handle:
        gate = handle.read()
    gate_name = os.path.splitext(os.path.basename(CLOCK_GATE_MODEL))[0]
    gates = os.path.join(build, 'clock_gates.v')
    with open(gates, 'w') as handle:
        for name, cell in sorted(cells_used.items()):
            if cell is not None and cell.is_clock_gate() and name not in modelled:
                handle.write(gate.replace(f'module {gate_name}', f'module {name}'))
                modelled.add(name)

    # cells without Liberty (taps, fillers) are written as empty modules
    physical = os.path.join(build, 'physical.v')
    with open(physical, 'w') as handle:
        for name, cell in sorted(cells_used.items()):
            if cell is None:
                handle.write(f'module {name} ();\nendmodule\n')
                modelled.add(name)

    missing = sorted(set(cells_used) - modelled)
    if missing:
        raise Failure(f'no simulation model of {", ".join(missing[:5])}')
    return [library, gates, physical]


def used_masters(modules, cells, blocks):
    used = {}
    for module in modules:
        for instance in module.instances:
            if instance.master in blocks:
                continue
            if instance.master in cells:
                used[instance.master] = cells[instance.master]
            elif instance.pins:
                raise Failure(f'{module.name}: no model of {instance.master} ({instance.name})')
            else:
                used[instance.master] = None
    return used


def simulate(level_name, sources, chain_count, cycles, build):
    generator = random.Random(1)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    stimulus = os.path.join(build, 'stimulus.hex')
    response = os.path.join(build, 'response.hex')
    digits = (chain_count + 3) // 4
    with open(stimulus, 'w') as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(chain_count))
            handle.write(f'{word:0{digits}x}\n')

    objects = os.path.join(build, 'obj')
    shutil.rmtree(objects, ignore_errors=True)
    command = ['verilator', '--binary', '--timing', '-j', str(THREADS), '--top-module', 'scan_shift_tb',
               '--Mdir', objects, '-o', 'scan_shift', '--timescale', '1ns/1ps',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-CFLAGS', '-O1']
    if level_name == 'top':
        command += ['--hierarchical', '+define+SCAN_TOP']
    command += [os.path.join(ROOT, 'tb', 'scan', 'scan_shift.vlt')] + sources
    command.append(os.path.join(ROOT, 'tb', 'scan', 'scan_shift_tb.sv'))
    build_seconds = run(command, os.path.join(build, 'verilator.log'), 3600)

    if os.path.exists(response):
        os.remove(response)
    run_seconds = run([os.path.join(objects, 'scan_shift'), f'+stimulus={stimulus}',
                       f'+response={response}', f'+cycles={cycles}'],
                      os.path.join(build, 'simulation.log'), 1800)
    with open(os.path.join(build, 'simulation.log')) as handle:
        if f'SHIFTED {cycles}' not in handle.read():
            raise Failure('simulation ended without shifting every cycle')

    outputs = [[] for _ in range(chain_count)]
    with open(response) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        raise Failure(f'{len(lines)} response lines for {cycles} cycles')
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r'[0-9a-f]+', line) or len(line) != digits:
            raise Failure(f'{relative(response)}:{number}: cannot read "{line}"')
        word = int(line, 16)
        for chain in range(chain_count):
            outputs[chain].append((word >> chain) & 1)
    print(f'simulation: {cycles} cycles, build {build_seconds:.0f} s, run {run_seconds:.1f} s')
    return patterns, outputs


def compare(pattern, output, length, parity):
    cycles = len(pattern)
    misses = sum(1 for cycle in range(length, cycles) if output[cycle] != pattern[cycle - length] ^ parity)
    if misses == 0:
        return None
    sent = sum(bit << cycle for cycle, bit in enumerate(pattern))
    seen = sum(bit << cycle for cycle, bit in enumerate(output))
    full = (1 << cycles) - 1
    found = None
    for delay in range(cycles - COMPARE_MARGIN):
        window = full ^ ((1 << delay) - 1)
        difference = ((sent << delay) ^ seen) & window
        if difference == 0 or difference == window:
            found = (delay, 'non-inverting' if difference == 0 else 'inverting')
            break
    text = f'{misses} of {cycles - length} bits differ'
    if found is not None:
        return f'{text}, output follows the input {found[0]} cycles later, {found[1]}'
    if seen in (0, full):
        return f'{text}, output stuck at {seen & 1}'
    return f'{text}, no delay matches'


def report(level, name, results):
    failed = 0
    for chain in level.chains:
        text = f'{name} chain {chain.index:2d}: '
        error = chain.error
        if error is None:
            polarity = 'inverting' if chain.parity else 'non-inverting'
            blocks = f' ({len(chain.blocks)} tile chains)' if chain.blocks else ''
            domain = ', '.join(sorted(chain.domains - {None})) or 'no clock'
            text += f'{chain.length} flops{blocks}, {polarity}, {domain}, '
            problems = chain.problems + ([results[chain.index]] if results.get(chain.index) else [])
            error = '; '.join(problems) or None
        if error is None:
            print(text + 'PASS')
        else:
            failed += 1
            print(text + f'FAIL: {error}')
    return failed


def check(level_name, database, tile_database, build):
    start = time.time()
    settings = LEVELS[level_name]
    require_tools(['openroad', 'yosys', 'verilator'])
    os.makedirs(build, exist_ok=True)
    synchronizer = synchronizer_pattern()

    # netlists
    sources = []
    blocks = {}
    tile_module = None
    if level_name == 'top':
        tile_path, tile_module = write_netlist(tile_database, 'irc_tile', build)
        sources.append(tile_path)
    path, module = write_netlist(database, settings['module'], build)
    sources.append(path)

    # cells
    modules = [module] + ([tile_module] if tile_module else [])
    masters = {instance.master for each in modules for instance in each.instances}
    cells = liberty.read(liberty_files(), wanted=masters)

    # chains by netlist
    if tile_module is not None:
        tile = trace_level(tile_module, cells, {}, LEVELS['tile']['chains'], synchronizer, build)
        blocks['irc_tile'] = tile
        broken = [chain.index for chain in tile.chains if chain.error is not None or chain.problems]
        print(f'irc_tile from {tile_database}: chains ' +
              ', '.join(f'{chain.index}: {chain.length}' for chain in tile.chains) +
              (f', failing {broken}' if broken else ''))
    level = trace_level(module, cells, blocks, settings['chains'], synchronizer, build)

    # shift
    results = {}
    traced = [chain for chain in level.chains if chain.error is None]
    if traced:
        models = write_models(used_masters(modules, cells, blocks), build)
        cycles = 2 * max(chain.length for chain in traced) + COMPARE_MARGIN
        patterns, outputs = simulate(level_name, models + sources, settings['chains'], cycles, build)
        for chain in traced:
            results[chain.index] = compare(patterns[chain.index], outputs[chain.index], chain.length, chain.parity)
    else:
        print(f'{module.name}: no chain traced, simulation not run')

    failed = report(level, module.name, results)
    misses = []
    if failed:
        misses.append(f'{failed} of {len(level.chains)} chains fail')
    if level.orphans:
        misses.append(f'{len(level.orphans)} scan flops on no chain (' + ', '.join(level.orphans[:3]) + ')')
    if level.orphan_blocks:
        misses.append(f'{len(level.orphan_blocks)} tile chains on no chain (' + ', '.join(level.orphan_blocks[:3]) + ')')
    if level_name == 'top' and not level.synchronizer_flops:
        misses.append('no synchronizer first stage matched in the netlist, so chain ends were not checked')
    flops = level.scan_flop_count + sum(blocks[module.instances[index].master].chains[chain].length
                                        for index, chain in level.block_chains())
    summary = f'{len(level.chains)} chains, {flops} scan flops, {time.time() - start:.0f} s'
    if misses:
        print(f'FAIL scan-shift {module.name}: ' + '; '.join(misses) + f' ({summary})')
        return 1
    print(f'PASS scan-shift {module.name}: {summary}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of a level netlist.')
    parser.add_argument('level', choices=sorted(LEVELS))
    parser.add_argument('--db', help='database of the level (default: its final database)')
    parser.add_argument('--tile-db', default=LEVELS['tile']['db'],
                        help='tile database joined below the top (default: %(default)s)')
    parser.add_argument('--build', help='work folder (default: build/scan/LEVEL)')
    arguments = parser.parse_args()

    os.chdir(ROOT)
    database = arguments.db or LEVELS[arguments.level]['db']
    build = os.path.abspath(arguments.build or os.path.join('build', 'scan', arguments.level))
    module = LEVELS[arguments.level]['module']
    try:
        return check(arguments.level, database, arguments.tile_db, build)
    except Failure as error:
        print(f'FAIL scan-shift {module}: {error}')
        return 1
    except Exception as error:
        print(f'FAIL scan-shift {module}: {type(error).__name__}: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
